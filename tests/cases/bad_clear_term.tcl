# Database with one video register off the clear term

read_db $::env(ODB)
set block [ord::get_db_block]

# Feed the first vid_lv register from its own output
foreach inst [$block getInsts] {
  if {[string match {u_core/u_video_out/vid_lv*} [$inst getName]]} {
    set data [$inst findITerm D]
    set output [[$inst findITerm Q] getNet]
    $data disconnect
    $data connect $output
    puts "planted: [$inst getName]/D on its own Q net [$output getName]"
    break
  }
}
write_db $::env(OUT)
