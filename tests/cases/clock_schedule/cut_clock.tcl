# Copy of a layout in which one carry register copy has lost its clock

source scripts/signoff/layout.tcl
set block [read_layout $::env(OWN_LAYOUT)]
set cut ""
foreach inst [$block getInsts] {
  if {[string match {*carry_copy\[0\]*} [plain [$inst getName]]]} { set cut $inst; break }
}
if {$cut eq ""} { error "no carry register copy in the layout" }
[$cut findITerm CLK] disconnect
write_db $::env(OWN_OUT)
puts "disconnected the clock of [plain [$cut getName]], into $::env(OWN_OUT)"
