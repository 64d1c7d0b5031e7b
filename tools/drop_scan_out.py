"""Copy of a netlist whose scan_out port becomes an inner wire, for the equivalence check."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
text = re.sub(r"\boutput(\s*\[[^\]]*\])?\s*scan_out\s*;", r"wire\1 scan_out;", text, count=1)
text = re.sub(r"(module\s+\w+\s*\()([^;]*?)\);",
              lambda m: m.group(1) + re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", m.group(2)) + ");",
              text, count=1)
open(target, "w").write(text)
