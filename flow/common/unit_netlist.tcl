# Module-kept synthesis, written out for scripts/unit_size.py
source [file join [file dirname [info script]] module_cells.tcl]
write_verilog -noexpr -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys_units.v
