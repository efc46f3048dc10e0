# WORST SLACK OF EACH CORNER
proc report_scene_slack {stage} {
  foreach scene $::env(CORNERS) {
    set found [sta::find_scene $scene]
    if {$found eq "NULL" || $found eq ""} {
      utl::error FLW 929 "No scene $scene in this session."
    }
    utl::info FLW 933 [format "%s, scene %s: setup %.3f ns, hold %.3f ns." $stage $scene \
      [sta::time_sta_ui [sta::worst_slack_scene $found max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $found min]]]
  }
}
