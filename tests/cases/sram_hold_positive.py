import re
import sys

source, target = sys.argv[1:]
text = open(source).read()

# The first hold table of the macro's Liberty starts at +0.010 ns, as a macro that needs its data held past the edge
match = re.search(r'(timing_type : hold_rising;.*?values\(")([-0-9.]+)', text, re.S)
text = text[:match.start(2)] + "0.010" + text[match.end(2):]

open(target, "w").write(text)
