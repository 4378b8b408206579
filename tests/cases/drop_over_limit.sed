# expect: FAIL VDD 14.14% over the 3.0% limit at offset 19.90 um, 1250 grade
s/^drop: VDD worst [0-9.]* mV, [0-9.]*%/drop: VDD worst 99.00 mV, 14.14%/
