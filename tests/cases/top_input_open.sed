# The scan_en pin of the third block in the trial column left open
/^  smr u_smr2 /s/\.scan_en(scan_en)/.scan_en()/
