# parasitics of a routed database for both corners, in a session of its
# own, because extraction rewrites the router's patches in the database
# that it reads
# The kit's extraction rules are nominal. The slow corner takes their
# capacitance times 1.12 and the fast one times 0.88, the spread that
# sign-off reads the corners with.
read_db $::env(ECO_EXTRACT_ODB)
foreach {corner factor} {slow 1.12 fast 0.88} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $::env(ECO_EXTRACT_PREFIX)_$corner.spef
}
