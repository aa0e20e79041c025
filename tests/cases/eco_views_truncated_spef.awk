NR > 400000 {
    exit
}
{
    print
}
