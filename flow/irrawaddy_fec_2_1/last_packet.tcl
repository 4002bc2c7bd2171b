# bit 39 of the next descriptor, mapped onto the spare kinds
# The descriptor builder's own logic gives the inputs: the complements of
# beat_valid and block_closes_window from their registers, count_zero (the
# window's R is 0) from the drain start, and mismatch_0 to mismatch_3, the
# bits in which drain_row differs from drain_repair_count - 1, from the drain
# end. The result drives the issue stage's bit 39 register in place of its
# tie cell, and the descriptor stations carry it to the port.
set last_packet_gates {
  {rows_low_same   nor2  west {A mismatch_0 B mismatch_1}}
  {rows_high_same  nor2  west {A mismatch_2 B mismatch_3}}
  {row_differs     nand2 west {A rows_low_same B rows_high_same}}
  {beat_valid      inv   west {A beat_valid_n}}
  {closes          nor2  west {A beat_valid_n B closes_window_n}}
  {closes_zero_n   nand2 west {A closes B count_zero}}
  {last_packet     oai22 west {A1 beat_valid A2 row_differs B1 closes_zero_n B2 closes_zero_n}}
}
