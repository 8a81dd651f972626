# Every standard cell becomes its SLVT twin, with the same function and far more leakage
s/_ASAP7_75t_[RL] /_ASAP7_75t_SL /
