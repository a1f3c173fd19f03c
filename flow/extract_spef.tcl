# ======================================================================
# extract_spef.tcl  Parasitics of a routed database, in a session of its own
# ======================================================================
# Extraction drops the router's patches from the session's database, so
# a stage that goes on to edit the layout extracts in a child session.
# IN is the routed database, SPEF the file to write.

source [file dirname [file normalize [info script]]]/session.tcl

read_db [require_file [env_or IN $out/6_route.odb]]
source $flow_dir/extract.tcl
extract_layout
if {![info exists ::env(SPEF)] || $::env(SPEF) eq ""} {
    error "extract_spef.tcl: SPEF is not set"
}
write_spef $::env(SPEF)
require_file $::env(SPEF)
