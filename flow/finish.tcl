# Final database

read_db $::env(IN_DB)

# Join the supplies of the cells added since the grid
global_connect

# Write the database for sign-off
set name $::env(LEVEL)
write_db $::env(OUT_DIR)/$name.odb
write_def $::env(OUT_DIR)/$name.def
write_verilog $::env(OUT_DIR)/$name.v
