# Hook: laypnr's own command for placement estimates that foretell extraction, behind a procedure of the
# project's, so that the leveling of release 1.7 (g125b/level.tcl, which sources this file) keeps to OpenROAD's
# commands. A tool without the command stops at the first call with Tcl's "invalid command name" error.

# Estimates from the placement that follow the extraction's RULES_FILE until the next set_wire_rc or set_layer_rc
proc estimates_from_extraction_rules {rules_file} {
    set_extraction_rules_file $rules_file
}
