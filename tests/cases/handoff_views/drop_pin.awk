# drops the LEF pin named by -v pin=NAME
$1 == "PIN" && $2 == pin {
    skipping = 1
}
skipping {
    if ($1 == "END" && $2 == pin)
        skipping = 0
    next
}
{
    print
}
