# Scan flip-flops

read_db $::env(IN_DB)

source [file join [file dirname [info script]] scan_swap.tcl]

write_db $::env(OUT_DIR)/scan.odb
write_def $::env(OUT_DIR)/scan.def
