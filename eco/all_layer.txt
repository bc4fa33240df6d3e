# Targets whose fix is placed as new cells in free sites, with every other cell locked
# F2 (the sequencer's snapshot registers): its smallest form is 16 gates, against 9 in the sequencer's spare
# cluster. On spares it spread over clusters 50 to 120 um away, and its long branches broke the slew limit.
^u_tile_seq\.
