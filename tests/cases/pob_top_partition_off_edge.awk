/^UNITS DISTANCE MICRONS/ {
  dbu = $4
}
$1 == "-" && $2 == "u_port6" {
  for (i = 1; i < NF; i++) {
    if ($i == "(") {
      $(i + 1) -= 2.16 * dbu
      break
    }
  }
}
{
  print
}
