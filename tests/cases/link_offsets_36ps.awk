# a session's offsets with every link receive register measured 36 ps early,
# judged against its schedule and tolerance as the clock-tree check judges it
BEGIN { FS = OFS = "\t" }
NR > 1 && $1 ~ /^u_link_rx\./ {
  measured = 36.0
  $4 = sprintf("%.1f", measured)
  $5 = sprintf("%.1f", $6 - measured)
  difference = measured - $3
  if (difference < 0) difference = -difference
  $9 = ($3 >= 0 && $3 <= $8 + 0 && measured <= $8 + 0 && difference <= $7 + 0) ? "pass" : "FAIL"
}
{ print }
