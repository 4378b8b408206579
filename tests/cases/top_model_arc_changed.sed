# Setup of req_valid for a rising input set to 160 ps at every slew and load, some
# 50 ps over the characterized table, for the model comparison of the trial column
/^    pin("req_valid") {/,/^    }/{
  /timing_type : setup_rising;/,/fall_constraint/{
    /^ *\(values(\)\?"[-0-9]/s/-\?[0-9][0-9.]*/160/g
  }
}
