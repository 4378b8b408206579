# Shift model: hold of scan_in[3] for a rising input, with every row slid three places
# along the data-slew index, so the 20 ps column holds the values of the 160 ps column
/^    pin("scan_in\[3\]") {/,/^    }/{
  /timing_type : hold_rising;/,/fall_constraint/{
    /^ *\(values(\)\?"[-0-9]/{
      s/"[^,"]*,[^,"]*,[^,"]*,/"/
      s/\(,[^,"]*\)"/\1\1\1\1"/
    }
  }
}
