set ::so::volts "0.7"
set ::so::sources [list [list "M6" [list "1674" "1176" "1962" "1464"]] [list "M6" [list "8946" "1176" "9234" "1464"]]]
set ::so::watts [list "_15993_" "5.33e-11" "_15994_" "1.32e-09" "clkbuf_leaf_22_array_clock" "2.1e-05"]
