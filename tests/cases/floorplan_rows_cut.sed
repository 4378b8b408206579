# No rows in front of the lane 0 buffer's pins, which are the rows that start west of
# replay bank 0 below y 30 um
/^ROW [^ ]* [^ ]* \([0-9]\{4\}\|[12][0-9]\{4\}\) \([0-9]\{4\}\|[12][0-9]\{4\}\) /d
