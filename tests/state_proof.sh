#!/usr/bin/env bash
# Proof that the arm sequence never reaches state code 7
#
# The sign-off mutant 15 sticks bit 2 of the sample control's state at 0 in
# the compare of the STATE_RUN case item, so that code 7 would act as
# STATE_RUN. This proves with Yosys's SAT solver, over every input and every
# state, that the next state is never 7 unless the state is 7 already, and
# that the mutated next state equals the true one in every state but 7. The
# state register is on the ungated clock, resets to STATE_IDLE and loads the
# next state in every cycle, so from reset the mutant changes nothing.
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=rtl
out=$PWD/build/state_proof
fault=""
while [ $# -gt 0 ]; do
    case "$1" in
        --rtl) rtl=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        # mutate bit 0 in place of bit 2, which STATE_LOAD then reaches
        --fault) fault=bit0; shift ;;
        *) echo "state_proof: unknown option $1" >&2; exit 2 ;;
    esac
done
source_file=$rtl/top/sample_control.v
command -v yosys > /dev/null || { echo "state_proof: FAIL, no yosys"; exit 2; }
[ -s "$source_file" ] || { echo "state_proof: FAIL, no $source_file"; exit 2; }
mkdir -p "$out"

# Take the next-state block into a module of its own, with a mutated copy
# Every signal that the block reads becomes a free input of that module.
echo "state_proof: reading $source_file${fault:+ with the fault $fault}"
python3 - "$source_file" "$out/state_next.v" "$fault" <<'EOF' || { echo "state_proof: FAIL, can't prepare the proof"; exit 2; }
import re
import sys

source, target, fault = sys.argv[1:4]
text = open(source).read()
start = text.index("    always @(*) begin\n        state_next = state;")
end = text.index("\n    end\n", start) + len("\n    end\n")
block = text[start:end]
if block.count("case (state)") != 1 or "STATE_RUN: begin" not in block:
    sys.exit("state_proof: the next-state block has changed")
for needed in ("localparam [2:0] STATE_IDLE = 3'd0;", "always @(posedge clock or negedge reset_n) begin\n        if (!reset_n) begin\n            state <= STATE_IDLE;",
               "        end else begin\n            state <= state_next;"):
    if text.count(needed) != 1:
        sys.exit("state_proof: the state register no longer resets to 0 and loads the next state in every cycle")
parameters = re.findall(r"^\s*localparam\b[^;]*;", text, re.M)
keywords = {"always", "begin", "end", "if", "else", "case", "endcase", "default", "state_next"}
names = sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", re.sub(r"\d*'[bdhBDH][0-9a-fA-F_]+", " ", block))) - keywords
               - {name for line in parameters for name in re.findall(r"\b([A-Z_][A-Z0-9_]*)\s*=", line)})
ports = []
for name in names:
    match = re.search(r"\b(?:input|output|wire|reg)\b\s*(?:wire|reg)?\s*(\[[^\]]+\])?\s*" + name + r"\b\s*[,;)]", text)
    if not match:
        sys.exit(f"state_proof: can't find the declaration of {name}")
    ports.append(f"    input wire {match.group(1) or ''} {name},")
kept = "{1'b0, state[1:0]}" if fault != "bit0" else "{state[2:1], 1'b1}"
mutant = block.replace("state_next", "state_next_mutant")
mutant = mutant.replace("case (state)", f"case (({kept} == STATE_RUN) ? STATE_RUN : state)")
lines = ["module state_next_proof ("] + ports + [
    "    output wire proof_never_seven,",
    "    output wire proof_mutant_equal",
    ");",
] + parameters + [
    "    reg [2:0] state_next;",
    "    reg [2:0] state_next_mutant;",
    block + mutant,
    "    assign proof_never_seven = (state == 3'd7) | (state_next != 3'd7);",
    "    assign proof_mutant_equal = (state == 3'd7) | (state_next_mutant == state_next);",
    "endmodule",
]
open(target, "w").write("\n".join(lines) + "\n")
print("state_proof: free inputs " + " ".join(names))
EOF

# Prove both properties over free inputs and a free state
cat > "$out/proof.ys" <<EOF
read_verilog -sv $out/state_next.v
hierarchy -top state_next_proof
proc
opt_clean
sat -prove proof_never_seven 1 -show-inputs -verify
sat -prove proof_mutant_equal 1 -show-inputs -verify
EOF
timeout 600 yosys -q -l "$out/proof.log" -s "$out/proof.ys" > /dev/null 2>&1
status=$?
grep -E "SAT proof finished|QED|FAIL|failed" "$out/proof.log" | sed 's/^/state_proof: /'
proved=$(grep -c "SAT proof finished - no model found: SUCCESS" "$out/proof.log")
if [ $status -eq 0 ] && [ "$proved" -eq 2 ]; then
    echo "state_proof: PASS, state code 7 is never reached and the mutant equals the design elsewhere"
    exit 0
fi
echo "state_proof: FAIL (exit $status, $proved of 2 properties proved), see $out/proof.log"
exit 1
