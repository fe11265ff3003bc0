set ::so::volts "0.63"
set ::so::watts [list "c1" "0.00252"]
