# expect: cannot read 'drop: VDD worst n/a mV
s/^\(drop: VDD worst \)[0-9.]*/\1n\/a/
