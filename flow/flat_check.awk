# Flat timing summary check

function fail(text) {
    print "flat timing: " mode " " corner ": " text
    failed = 1
}

function number(text) {
    return text ~ /^-?[0-9]+(\.[0-9]+)?$/
}

$1 != mode || $2 != corner {
    fail("line of another session: " $0)
    next
}

$3 == "end" && NF == 3 {
    ended = 1
    next
}

$3 == "reference" && NF == 5 && $5 == "ideal" {
    next
}

$3 == "reference" && number($5) && $6 == "ps" && $7 == "at" {
    next
}

# Setup and hold: WNS W ps, TNS T ps, E ends, F failing
($3 == "setup" || $3 == "hold") && $4 == "WNS" && NF == 13 && number($5) && $7 == "TNS" && number($8) \
        && number($10) && $11 == "ends," && number($12) && $13 == "failing" {
    seen[$3] = 1
    if ($12 > 0 || $5 < 0)
        fail($3 " WNS " $5 " ps, TNS " $8 " ps, " $12 " failing ends")
    next
}

($3 == "setup" || $3 == "hold") && $4 == "path" && number($5) {
    next
}

# Electrical limits: ..., F failing
$3 ~ /^max_(slew|capacitance|fanout)$/ && $NF == "failing" && number($(NF - 1)) {
    seen[$3] = 1
    if ($(NF - 1) > 0)
        fail($3 " " $(NF - 1) " failing pins")
    next
}

{
    fail("unread line: " $0)
}

END {
    if (NR == 0)
        fail("empty summary " FILENAME)
    count = split(checks, names, " ")
    for (item = 1; item <= count; item++)
        if (!(names[item] in seen))
            fail("no " names[item] " line in " FILENAME)
    if (!ended)
        fail("no end line in " FILENAME ", so the session did not finish")
    exit failed
}
