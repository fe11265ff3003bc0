set ::so::volts "0.63"
set ::so::watts [list "c0" "0.00252"]
