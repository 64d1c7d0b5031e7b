"""Writes the equivalence job from tools/equiv.yaml, with the libraries and thread count filled in."""
import sys

template, threads, target = sys.argv[1:4]
libraries = sys.argv[4:]
if not libraries:
    sys.exit("no libraries given")

text = open(template).read()
text = text.replace("@LIBS@", ", ".join(f"'{path}'" for path in libraries))
text = text.replace("@THREADS@", threads)
open(target, "w").write(text)
