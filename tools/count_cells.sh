#!/bin/sh
# summary of the cell usage report of gatesyn: cells, flops, clock gates, threshold mix and areas
awk '
  $2 ~ /^[0-9.]+$/ && $3 ~ /_ASAP7_75t_/ {
    cells += $1; area += $2
    if ($3 ~ /^(DFF|SDF)/) flops += $1
    if ($3 ~ /^ICG/) gates += $1
    vt = $3; sub(/.*_ASAP7_75t_/, "", vt); by_vt[vt] += $1
  }
  $2 ~ /^[0-9.]+$/ && $3 ~ /^fakeregfile/ { macros += $1; macro_area += $2 }
  END {
    printf "cells %d\nflops %d\nclock_gates %d\ncell_area_um2 %.1f\nmacros %d\nmacro_area_um2 %.1f\n", cells, flops, gates, area, macros, macro_area
    printf "rvt %d\nlvt %d\nslvt %d\nslvt_pct %.1f\n", by_vt["R"], by_vt["L"], by_vt["SL"], cells ? 100 * by_vt["SL"] / cells : 0
  }' "$1"
