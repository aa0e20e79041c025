$2 == "clknet_0_clk" && /^\*[0-9]+ / {
    trunk = $1
}
/^\*D_NET / {
    net = $2
}
/^\*RES/ || /^\*CAP/ || /^\*END/ {
    section = $1
}
net == trunk && section == "*RES" && NF == 4 {
    $4 = $4 * 20
}
{
    print
}
