# scan_en moved from the east edge to an M5 track on the north edge, clear of the macros,
# where the block above has no partner for it
/^    - scan_en + NET scan_en /,/;$/{
s/+ LAYER M4 ( -42 -12 ) ( 42 12 )/+ LAYER M5 ( -12 -42 ) ( 12 42 )/
s/+ FIXED ( [0-9]* [0-9]* )/+ FIXED ( 20172 184908 )/
}
