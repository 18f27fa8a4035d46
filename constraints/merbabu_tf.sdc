# Merbabu-TF layout constraints

# The layout is timed in functional mode. Shift paths are covered there too,
# because the scan data pins keep their checks while scan_en is held low.
source constraints/func.sdc
