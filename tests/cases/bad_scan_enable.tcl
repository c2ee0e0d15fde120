# Database with one scan flop on the raw scan_en

read_db $::env(ODB)
set block [ord::get_db_block]

# Move the first scan flop's SCE to the scan_en pad
set raw [[[$block findInst pad_scan_en] findITerm p2c] getNet]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm SCE]
    $pin disconnect
    $pin connect $raw
    puts "moved [$inst getName]/SCE to [$raw getName]"
    break
  }
}
write_db $::env(OUT)
