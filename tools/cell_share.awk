# ----------------------------------------------------------------------------
# cell_share.awk : cell totals and threshold shares from a count
# ----------------------------------------------------------------------------

NF == 3 && $1 ~ /^[0-9]+$/ && $3 ~ /_ASAP7_75t_/ {
  cells += $1
  area  += $2
  # Buffers and tie cells are left out of the logic count.
  if ($3 ~ /^(BUF|TIE)/) buffers += $1
  if ($3 ~ /^(DFF|SDF|DHL|DLL)/) registers += $1
  flavour = $3
  sub(/.*_ASAP7_75t_/, "", flavour)
  vt[flavour] += $1
  next
}

NF == 3 && $1 ~ /^[0-9]+$/ && $3 !~ /^(cells|ports)$/ {
  macros += $1
  macro_names = macro_names " " $3
}

END {
  printf "cells             %8d\n", cells
  printf "logic_cells       %8d\n", cells - buffers
  printf "buffers_and_ties  %8d\n", buffers
  printf "registers         %8d\n", registers
  printf "cell_area_um2     %10.1f\n", area
  printf "macros            %8d%s\n", macros, macro_names
  split("R L SL", order, " ")
  for (i = 1; i <= 3; i++) {
    share = cells ? 100.0 * vt[order[i]] / cells : 0
    printf "share_%-12s %7.1f%%  (%d)\n", order[i] == "R" ? "RVT" : order[i] == "L" ? "LVT" : "SLVT", share, vt[order[i]]
  }
}
