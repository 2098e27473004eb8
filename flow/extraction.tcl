# Extraction as sign-off's corners read it

# The platform's wire values give every via a tenth of the resistance that the technology LEF
# and sign-off's extraction give it. That made the routed partition read 0.26 ns too fast (run
# r23), so the cuts get the LEF's values back, in ohms a cut for extraction and in kilohms for
# the estimates.
set cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
foreach {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  if {$layer ne "Cont"} {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
}

# The extraction rules are nominal. Sign-off times its slow corner on their capacitance times
# 1.12 and its fast corner times 0.88, and so does every extraction here: the SPEF of a corner
# carries its scale in the capacitance unit, as sign-off's own files do.
set cap_scale(slow) 1.12
set cap_scale(typ) 1.0
set cap_scale(fast) 0.88

# extract_corners STEM CORNERS: extract once, then write STEM_CORNER.spef for each corner and read it.
# The router's own extractor read the partition's weak-gate paths 0.05 to 0.10 ns faster than
# sign-off's (run r23), so the routed level is extracted by the open extractor that sign-off runs,
# from the stage's DEF in a session of its own (flow/extract_open.tcl).
proc extract_corners {stem corners} {
  set nominal ${stem}_nominal_[join $corners _].spef
  set def ${stem}_extract.def
  write_def $def
  set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $nominal
  set ::env(EXTRACT_CUTS) $::cut_ohms
  if {[catch {exec $openroad -no_splash -no_init -threads 1 -exit $::env(FLOW_DIR)/extract_open.tcl \
                 >& ${stem}_extract.log} message] || ![file exists $nominal]} {
    error "extraction of $def failed, see ${stem}_extract.log: $message"
  }
  file delete $def
  foreach corner $corners {
    set in [open $nominal]
    set out [open ${stem}_$corner.spef w]
    while {[gets $in line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        set line "*C_UNIT $::cap_scale($corner) PF"
      }
      puts $out $line
    }
    close $in
    close $out
    if {[llength $corners] > 1} {
      read_spef -corner $corner ${stem}_$corner.spef
    } else {
      read_spef ${stem}_$corner.spef
    }
  }
  file delete $nominal
}
