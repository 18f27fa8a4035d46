# Extraction as at sign-off

source [file join [file dirname [info script]] settings.tcl]

# Read the routed layout
foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Extract with the platform's rules
# The cut layers keep the LEF's resistance, because no estimate values are set here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
