# Swaps tx_data[4] and tx_data[5] in a pin order file; the pin order check must fail on it
s/,tx_data\[4\],/,swapped_pin,/
s/,tx_data\[5\],/,tx_data[4],/
s/,swapped_pin,/,tx_data[5],/
