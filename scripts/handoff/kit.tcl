# Kit Liberty of one corner, the groups and releases that the flow reads
proc read_kit_liberty {corner} {
  set platform $::env(PLATFORM_DIR)
  set kit_corner [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
      lassign [split $group _] name release
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}_${kit_corner}_nldm_$release
    }
  }
}

proc fail {message} {
  puts "read-back: FAIL: $message"
  exit 1
}
