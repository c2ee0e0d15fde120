# Model whose vid_data[5] rises 0.5 ns later than the chip
/^    pin\("vid_data\[5\]"\)/ { inside = 1 }
inside && /^        cell_rise\(/ { table = 1 }
inside && table && /values\(/ {
  match($0, /"[^"]+"/)
  count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
  shifted = ""
  for (i = 1; i <= count; i++) shifted = shifted (i > 1 ? "," : "") sprintf("%.5f", values[i] + 0.5)
  $0 = substr($0, 1, RSTART) shifted substr($0, RSTART + RLENGTH - 1)
  table = 0
  inside = 0
}
{ print }
