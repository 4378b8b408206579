# Setup of req_valid for a rising input, with every row slid three places along
# the data-slew index, so the 20 ps column holds the values of the 160 ps column
/^    pin("req_valid") {/,/^    }/{
  /timing_type : setup_rising;/,/fall_constraint/{
    /^ *\(values(\)\?"[-0-9]/{
      s/"[^,"]*,[^,"]*,[^,"]*,/"/
      s/\(,[^,"]*\)"/\1\1\1\1"/
    }
  }
}
