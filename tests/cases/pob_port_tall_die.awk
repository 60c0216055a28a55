# die 30% taller than the core's square rows
$1 == "DIEAREA" {
  $8 = int($8 * 1.3)
}
{
  print
}
