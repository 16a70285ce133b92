# Parasitics of a routed database at one corner

read_db $::env(VIEWS_ODB)

define_process_corner -ext_model_index 0 $::env(VIEWS_CORNER)
extract_parasitics -ext_model_file $::env(VIEWS_RULES)

# The flow's rules are nominal. The slow and fast corners scale coupling and
# ground capacitance as sign-off does, 12% up or down.
lassign $::env(VIEWS_RC_FACTORS) resistance capacitance
adjust_rc -res_factor $resistance -cc_factor $capacitance -gndc_factor $capacitance
write_spef $::env(VIEWS_SPEF)
