# ECO: PARASITICS OF ONE CORNER OF A ROUTED DATABASE
# Extracts HMF_DB at HMF_CORNER into HMF_HANDOFF with the corner scaling HMF_RC_SCALING ("kit" or "signoff",
# see corner_rc_factors in corners.tcl), and writes beside it each net's pins and places at the extraction.
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco_snapshot.tcl

# PARASITICS OF ONE CORNER
set corner $::env(HMF_CORNER)
set database $::env(HMF_DB)
if {![file exists $database]} {
  error "Parasitics: database $database is missing"
}
file mkdir $::env(HMF_HANDOFF)
read_db $database
set design [[ord::get_db_block] getName]
set path $::env(HMF_HANDOFF)/${design}_$corner.spef
extract_corner $corner $path $::env(HMF_RC_SCALING)

# PINS AND PLACES AT THE EXTRACTION
# The ECO sessions compare each net's pins with these and estimate the nets that changed, except a net that
# lost one input pin to a new instance beside the old one, whose wire they keep.
hmf_eco_write_snapshot $::env(HMF_HANDOFF)/${design}_$corner.pins

set stream [open $path]
set header [regexp -line {^\*SPEF} [read $stream 4096]]
set nets 0
while {!$nets && ![eof $stream]} {
  set nets [regexp -line {^\*D_NET } [read $stream 4000000]]
}
close $stream
if {!$header || !$nets} {
  error "Parasitics: $path has no SPEF header or no net"
}
puts "Parasitics: wrote $path, [file size $path] bytes"
