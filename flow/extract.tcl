# Extraction of one corner
source flow/common.tcl
read_db $::env(EXTRACT_ODB)
extract_corner $::env(CORNER) $::env(EXTRACT_SPEF)
