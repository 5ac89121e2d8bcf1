# The kit's NLDM library of one cell group, threshold and corner, by the date
# stamp that the platform's own library lists name. A glob alone is not
# enough: SIMPLE RVT at FF has two files (211120 and 250407).
proc kit_nldm_lib {group vt corner} {
  set stamps {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122 SEQ 220123}
  if {![dict exists $stamps $group]} {
    error "kit_nldm_lib: no date stamp for cell group $group"
  }
  set base $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_[dict get $stamps $group]
  foreach file [list $base.lib $base.lib.gz] {
    if {[file exists $file]} {
      return $file
    }
  }
  error "kit_nldm_lib: $base.lib(.gz) not found"
}
