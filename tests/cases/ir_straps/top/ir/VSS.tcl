set ::so::volts "0.63"
set ::so::watts [list "u_pair_a" "0.00252" "t0" "0.0001"]
