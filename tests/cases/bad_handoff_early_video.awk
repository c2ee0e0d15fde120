# Early view whose vid_data[5] falls 10 ps later than at its pad
/^    pin\("vid_data\[5\]"\)/ { inside = 1 }
inside && /^        cell_fall\(/ { table = 1 }
inside && table && /values\(/ {
  match($0, /"[^"]+"/)
  count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
  shifted = ""
  for (i = 1; i <= count; i++) shifted = shifted (i > 1 ? "," : "") sprintf("%.5f", values[i] + 0.01)
  $0 = substr($0, 1, RSTART) shifted substr($0, RSTART + RLENGTH - 1)
  table = 0
  inside = 0
}
{ print }
