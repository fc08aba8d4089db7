import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

# the output becomes a wire of the same range, so its drivers keep their nets
declaration = re.compile(r"^(\s*)output(\s+wire)?(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(lambda m: m.group(1) + "wire" + (m.group(3) or "") + " " + port + ";", text, count=1)
if count != 1:
    sys.exit(f"{port} is not an output of {source}")

head_start = text.index("module ")
head_end = text.index(");", head_start)
head = text[head_start:head_end]
head = re.sub(r"\s*,\s*" + re.escape(port) + r"\b(?!\s*\()", "", head, count=1)
head = re.sub(r"\b" + re.escape(port) + r"\s*,\s*", "", head, count=1)
open(target, "w").write(text[:head_start] + head + text[head_end:])
