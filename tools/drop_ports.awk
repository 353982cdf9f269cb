# ----------------------------------------------------------------------------
# drop_ports.awk : copy a netlist with some outputs turned into wires
# ----------------------------------------------------------------------------

# Ports to drop, apart by blanks
BEGIN {
  count = split(ports, names, " ")
  for (i = 1; i <= count; i++) drop[names[i]] = 1
  done = count == 0
}

# Only the first module's header and declarations change.
!done && header == "" && /^[ \t]*module[ \t]/ { collecting = 1 }

!done && collecting {
  header = header $0 " "
  if ($0 !~ /\);/) next
  collecting = 0
  start = index(header, "(")
  stop = index(header, ");")
  count = split(substr(header, start + 1, stop - start - 1), list, ",")
  kept = ""
  for (i = 1; i <= count; i++) {
    name = list[i]
    gsub(/[ \t]/, "", name)
    bare = name
    sub(/^\\/, "", bare)
    if (bare in drop) continue
    kept = kept (kept == "" ? "" : ", ") name
  }
  print substr(header, 1, start) kept ");"
  next
}

!done && /^[ \t]*output[ \t]/ {
  name = $NF
  sub(/;$/, "", name)
  sub(/^\\/, "", name)
  if (name in drop) sub(/output/, "wire")
}

!done && /^[ \t]*endmodule/ { done = 1 }

{ print }
