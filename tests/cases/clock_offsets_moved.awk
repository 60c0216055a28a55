# the schedule with u_tx_queue.u_data2's memory listed 60 ps earlier than built
BEGIN { FS = OFS = "\t" }
$1 == "u_tx_queue.u_data2.u_macro" { $2 += 60; $3 += 60 }
{ print }
