source flow/common.tcl

# EXTRACTION IN A SESSION OF ITS OWN
# extract_parasitics drops the router's patches (small metal added for
# minimum area) from the wires that it reads. A session that edits a routed
# database and writes it again therefore takes its parasitics from this one,
# which reads the same database, writes only the SPEF and never the database.
read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
