# ----------------------------------------------------------------------
# annotation.tcl    Loaded drivers without parasitics
# ----------------------------------------------------------------------

# Drivers that the SPEF leaves bare and that drive a load. Bare drivers
# with no load (unused carries, open outputs of spare cells and ties)
# are counted apart. Returns {loaded bare}.
proc loaded_unannotated {} {
  sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
    error "annotation: the parasitic annotation report was not read"
  }
  set loaded {}
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found \d+ } $name]} {
      continue
    }
    if {[string first / $name] < 0} {
      set net [get_nets -quiet $name]
    } else {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "annotation: unannotated driver $name not found"
      }
      set net [$pin net]
    }
    if {$net ne "" && $net ne "NULL"
        && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend loaded $name
    }
  }
  return [list $loaded $bare]
}
