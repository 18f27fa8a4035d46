# Edge-veto ECO: the level's final database

source [file join [file dirname [info script]] settings.tcl]
set out_dir $::env(OUT_DIR)
set name $::env(LEVEL)

# Read the spliced layout and write the level's database and netlist
foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(FINAL_DEF)
write_db $out_dir/$name.odb
write_def $out_dir/$name.def
write_verilog $out_dir/$name.v
