set ::so::volts "0.63"
