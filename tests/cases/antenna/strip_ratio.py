import re
import sys

# Drops every antenna ratio from the first marker of a report, so that it cannot be judged.
source, target = sys.argv[1], sys.argv[2]
with open(source) as stream:
    text = stream.read()
start = text.find("<item>")
end = text.find("</item>", start)
if start < 0 or end < 0:
    sys.exit(f"{source} holds no marker")
marker = re.sub(r"\s*<value>\[#(m1_ratio|sum_\w+)\][^<]*</value>", "", text[start:end])
with open(target, "w") as stream:
    stream.write(text[:start] + marker + text[end:])
print(re.search(r"<category>([^<]*)</category>", marker).group(1).strip("'"))
