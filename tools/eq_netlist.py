import re
import sys

# The scan outputs become inner wires, since the reference has them removed, and
# the tap cells go.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

text, count = re.subn(r"\n\s*scan_out,", "\n", text, count=1)
if count == 0:
    text, count = re.subn(r",\s*\n\s*scan_out\)", ")", text, count=1)
if count == 0:
    sys.exit("scan_out is not in the port list of " + source)
text, count = re.subn(r"\boutput (\[\d+:\d+\] )?scan_out;", r"wire \1scan_out;", text, count=1)
if count == 0:
    sys.exit("scan_out has no output declaration in " + source)
text = re.sub(r"\n\s*TAPCELL\w* \S+ \(\);", "", text)

open(target, "w").write(text)
