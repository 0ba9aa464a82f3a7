# ----------------------------------------------------------------------------
# handoff_sdc_misspelt_port.sed
# Hand-off constraints with one misspelt port
# ----------------------------------------------------------------------------

s/{ld_valid /{ld_vaild /
