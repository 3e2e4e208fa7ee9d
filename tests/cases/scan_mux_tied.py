#!/usr/bin/env python3
"""Copy of a metal ECO's final DEF with one muxed spare's scan input moved to its cluster's tie net."""
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: scan_mux_tied.py FINAL.def SPARE_AO22 OUT.def")
source, mux, out = sys.argv[1:]
cluster = re.match(r"spare_(c\d+)_ao22$", mux)
if not cluster:
    sys.exit("scan_mux_tied.py: %s is not a spare AO22" % mux)
pin = "( %s A2 )" % mux
tie = "- spare_%s_low " % cluster.group(1)
text = open(source).read()
if text.count(pin) != 1:
    sys.exit("scan_mux_tied.py: %s A2 is not on exactly one net" % mux)
text = text.replace(" " + pin, "", 1)
at = text.find(tie)
if at < 0:
    sys.exit("scan_mux_tied.py: no net spare_%s_low" % cluster.group(1))
at += len(tie)
text = text[:at] + pin + " " + text[at:]
open(out, "w").write(text)
