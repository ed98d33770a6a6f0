#!/usr/bin/env bash
# Chain file read-back with faulty copies
set -euo pipefail
cd "$(dirname "$0")/../.."

usage="usage: tests/scan/run_chain_file_check.sh NETLIST CHAIN_FILE FOLDER [--used TABLE --reference JSON]"
netlist=${1:?$usage}
chain_file=${2:?$usage}
folder=${3:?$usage}
shift 3
start=$(date +%s)
if [ ! -f "$chain_file" ]; then
  echo "run_chain_file_check: no chain file at $chain_file"
  exit 1
fi
mkdir -p "$folder"
rm -f "$folder"/*.txt "$folder"/*.log

# Write the faulty copies. Each edit lands in the middle of chain 3, or of the last chain when there are fewer.
edit() {
  awk -v fault="$1" '
    /^chain / { chain = $2; length_of[chain] = $6 }
    { line[NR] = $0; chain_of[NR] = chain }
    END {
      target = (3 in length_of) ? 3 : chain
      middle = int(length_of[target] / 2)
      for (n = 1; n <= NR; n++) {
        split(line[n], word, " ")
        if (chain_of[n] == target && word[1] == "cell" && word[2] == middle) here = n
      }
      for (n = 1; n <= NR; n++) {
        text = line[n]
        if (fault == "swapped" && n == here) {
          split(line[n + 1], next_word, " ")
          text = word_line(line[n], next_word[3])
        } else if (fault == "swapped" && n == here + 1) {
          split(line[here], this_word, " ")
          text = word_line(line[n], this_word[3])
        } else if (fault == "flipped" && n == here) {
          sub(/[01]$/, substr(text, length(text)) == "1" ? "0" : "1", text)
        } else if (fault == "truncated" && n > here) {
          exit
        } else if (fault == "unparsed" && n == here) {
          sub(/ [01]$/, "", text)
        } else if (fault == "chain_missing" && chain_of[n] == target && chain_of[n] != "") {
          continue
        }
        print text
      }
    }
    function word_line(text, name,    part) {
      split(text, part, " ")
      return part[1] " " part[2] " " name " " part[4]
    }' "$chain_file"
}

# Check the good file, then each faulty copy
faults=(swapped flipped truncated unparsed chain_missing)
failed=0
echo "run_chain_file_check: good file $chain_file"
if python3 tests/scan/check_chain_file.py "$netlist" "$chain_file" "$@" > "$folder/good.log"; then
  echo "run_chain_file_check: good file passes, as it must"
else
  tail -3 "$folder/good.log"
  echo "run_chain_file_check: good file fails"
  failed=1
fi
for fault in "${faults[@]}"; do
  edit "$fault" > "$folder/$fault.txt"
  if cmp -s "$chain_file" "$folder/$fault.txt"; then
    echo "run_chain_file_check: the $fault copy is no different from the good file"
    failed=1
    continue
  fi
  if python3 tests/scan/check_chain_file.py "$netlist" "$folder/$fault.txt" "$@" > "$folder/$fault.log"; then
    echo "run_chain_file_check: $fault copy passes, but must fail"
    failed=1
  else
    echo "run_chain_file_check: $fault copy fails, as it must: $(grep -m1 -E 'DIFFERENCE|FAIL' "$folder/$fault.log")"
  fi
done
if [ "$failed" -ne 0 ]; then
  echo "run_chain_file_check: FAILED in $(( $(date +%s) - start )) s"
  exit 1
fi
echo "run_chain_file_check: passed, good file and ${#faults[@]} faulty copies as expected, in $(( $(date +%s) - start )) s"
