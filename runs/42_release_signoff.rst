Run 42: release sign-off of release 1.5, both parts
===================================================

``make signoff SIGNOFF_FLAGS="--release -j 6"`` ran on a clean checkout of
commit d11e4ee with an empty build folder, beside two DRC draws of two cores
each (run 41). ``signoff-bugfix`` rebuilt release 1.1's layout and release
1.2's functional ECO, whose final DEF is the start of the frozen check, then
laid out release 1.5 at 1.0 GHz. The final DEF equals run 38's byte for byte
(sha256 90d37e8a...). It ended::

    SIGNOFF PASS posadas_clb_bugfix: 30 passed; not applicable: lock, antenna, levels, faults
    signoff-bugfix took 4826 s

and every project check passed: check-layout, check-targets, scan-shift,
scan-en-delay, reset-x, check-model at SS and FF, bugfix-check-model-bad
(which saw the slowed model fail in the pair output group, as it must) and
crc-distance. record compared 25 figures with runs/signoff.csv and passed, so
the figures are those of runs 38 and 39. The checkout stood where no locked
limits were beside it, so lock was not applicable there. ``signoff run ...
--only lock`` passed on both configurations in the working tree at commit
a8b0a44, whose configurations and limits are those of d11e4ee. The excerpt
is 42_signoff_excerpt.txt.

``signoff-bugfix-grade`` then laid out the grade. Its final DEF equals run
38's byte for byte (sha256 e818a2c3...), and it ended::

    SIGNOFF PASS posadas_clb_bugfix_1200: 30 passed; not applicable: lock, antenna, levels, faults
    signoff-bugfix-grade took 4304 s

with every project check passing: check-layout, check-targets, scan-shift,
scan-en-delay, reset-x and check-model. record passed here too. The whole
run took 152 min 10 s.

Not judged here: DRC beyond sign-off's own draw (run 41), and the sign-offs
of releases 1.2 to 1.4 (``make signoff-releases``), which were not run at
this commit.
