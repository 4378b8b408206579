# expect: irdrop_19.90_1250.log: the run did not finish
/^drop: VSS fed from /,$d
