# Early view without the hold arc of bd
/^    pin\(/ { pin = $0 }
/^      timing\(\) \{$/ { group = ""; collecting = 1 }
collecting {
  group = group $0 "\n"
  if (/^      \}$/) {
    collecting = 0
    if (pin !~ /"bd"/ || group !~ /timing_type : hold_rising;/) printf "%s", group
  }
  next
}
{ print }
