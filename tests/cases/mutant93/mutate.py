import re
import sys

# Write a copy of the dispatch unit in which one register of the open-string block loads under the
# inverted condition, as the mutant check draws it. Every other register keeps the true condition.
source, target, suffix, register = sys.argv[1:5]
text = open(source).read()

block = "  always_ff @(posedge clk) begin\n    if (build && starts) begin\n"
load = re.search(rf"^      {register} <= (starting\.\w+);\n", text, re.M)
if block not in text or load is None:
    sys.exit(f"{source}: no load of {register} under 'build && starts'")

text = text.replace(load.group(0), "", 1)
mutated = (f"  always_ff @(posedge clk) begin\n    if (!(build && starts)) begin\n"
           f"      {register} <= {load.group(1)};\n    end\n  end\n\n")
text = text.replace(block, mutated + block, 1)
text = re.sub(r"^module dispatch\b", f"module dispatch_{suffix}", text, count=1, flags=re.M)
open(target, "w").write(text)
