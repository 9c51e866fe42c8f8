# drops every timing group of the pin named by -v pin=NAME
!inside && index($0, "pin(\"" pin "\")") {
    inside = 1
    depth = 0
}
inside && !skipping && /timing\(\)/ {
    skipping = 1
    level = 0
}
{
    opened = gsub(/\{/, "{")
    closed = gsub(/\}/, "}")
    if (skipping) {
        level += opened - closed
        if (level <= 0)
            skipping = 0
        next
    }
    if (inside) {
        depth += opened - closed
        if (depth <= 0)
            inside = 0
    }
    print
}
