# Bad input of the fill timing check

The four TSV files are the output of `scripts/fill_timing.tcl` (through `make
check-fill-timing`) on release 1.1's closed block (`base_closed` of the clean
build of commit dcc5c57), filled by `scripts/fill.py`, before the closure
stage kept any margin for the fill. `make check-fill-timing-bad` runs
`scripts/fill_timing.py` on them with closure margins of 0, which must fail:
the setup bound is 0.138 ns and the slack with the fill at the slow corner
is -0.011 ns.
