# Model without the arc of vid_data[5]
/^    pin\("vid_data\[5\]"\)/ { inside = 1 }
inside && /^      timing\(\)/ { skip = 1 }
skip {
  if (/^      \}/) { skip = 0; inside = 0 }
  next
}
{ print }
