# Planted fault: bank 0 sees the ring word in bank 1's write cycles
s/assign bank0_wdata = write_word \& {64{bank0_write}};/assign bank0_wdata = write_word \& {64{bank1_write}};/
