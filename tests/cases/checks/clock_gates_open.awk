# Ties the enable of every integrated clock gate high, so that no clock ever stops
/^[ \t]*ICG[A-Za-z0-9_]+[ \t]/ { in_gate = 1 }
in_gate { gsub(/\.ENA\([^()]*\)/, ".ENA(1'b1)") }
in_gate && /\);/ { in_gate = 0 }
{ print }
