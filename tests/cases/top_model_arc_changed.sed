# Setup of req_valid for a rising input set to 300 ps at every slew and load, over the
# characterized table (up to 215 ps), for the model comparison of the trial column
/^    pin("req_valid") {/,/^    }/{
  /timing_type : setup_rising;/,/fall_constraint/{
    /^ *\(values(\)\?"[-0-9]/s/-\?[0-9][0-9.]*/300/g
  }
}
