# leaves the scan input of the thousandth scan flop unconnected
/\.SI\(/ && ++flops == 1000 {
    sub(/\.SI\([^()]*\)/, ".SI()")
}
{ print }
