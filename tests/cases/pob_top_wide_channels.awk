# u_port3 16 rows south, the transmit header macro 4 rows north
/^UNITS DISTANCE MICRONS/ {
  dbu = $4
}
$1 == "-" && ($2 == "u_port3" || $2 == "u_tx_queue.u_header.u_macro") {
  for (i = 1; i < NF; i++) {
    if ($i == "(") {
      $(i + 2) += ($2 == "u_port3" ? -4.32 : 1.08) * dbu
      break
    }
  }
}
{
  print
}
