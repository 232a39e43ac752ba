rebuild-04: release 2.0's layout rebuilt on this machine
=========================================================

Before the derivative was laid out again with the crossing repair, its
last released layout was rebuilt for comparison: ``make ras8`` at 8
threads in a clean checkout of commit 63cd48e, with an empty build folder.
The final DEF came out with sha256
15d12b0eeacd326363a6bd40257fe9a27b2fb414d9be8ff60fd55fa5ca1fab0c, run
ras8-06's and release 2.0's byte for byte, in about 12 minutes beside
other runs. So the flow repeats on this machine, and the figures of
release 2.0 that runs ras8-09 to ras8-11 compare against are read from
this build: the latest clock arrival at the clock-tree stage (2.714 ns at
slow, with placement parasitics) and the global route's final congestion
report (1,562 edges over, 123% at the tightest gcells, at the east end of
the channel of banks 0 and 1).
