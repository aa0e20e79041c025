/^    pin\("rd_valid"\)/ {
    pin = 1
}
/^    pin\(/ && !/"rd_valid"/ {
    pin = 0
}
pin && /^ *cell_rise\(/ {
    table = 1
}
table && /^ *values\(/ {
    match($0, /"[^"]*"/)
    count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
    scaled = ""
    for (i = 1; i <= count; i++) {
        scaled = scaled (i > 1 ? "," : "") sprintf("%.5f", values[i] * 1.01)
    }
    sub(/"[^"]*"/, "\"" scaled "\"")
    table = 0
}
{
    print
}
