#!/usr/bin/env bash
# ==============================================================================
# stage.sh
# Runs a layout step when its inputs' content changed
# ==============================================================================
set -euo pipefail

# stage.sh STAMP_DIR NAME OUTPUT CONFIGS SECTIONS -- INPUTS... -- COMMAND...
# CONFIGS is one settings file or several, separated by colons.

stamp_dir=$1
name=$2
output=$3
IFS=: read -r -a configs <<< "$4"
sections=$5
shift 5
[ "$1" = "--" ] || { echo "stage.sh: missing -- before the inputs" >&2; exit 2; }
shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
[ $# -gt 0 ] || { echo "stage.sh: missing -- before the command" >&2; exit 2; }
shift

# Settings sections of the config files, by their ruled titles
settings() {
  awk -v wanted="$sections" '
    BEGIN { n = split(wanted, list, ","); for (i = 1; i <= n; i++) keep[list[i]] = 1 }
    FNR == 1 { section = "" }
    /^# -{20,}$/ { ruled = 1; next }
    ruled && /^# [A-Z]/ { section = substr($0, 3); ruled = 0; next }
    { ruled = 0 }
    section in keep && !/^#/ && NF > 0 { print section ": " $0 }
  ' "${configs[@]}"
}

IFS=, read -r -a wanted <<< "$sections"
for section in "${wanted[@]}"; do
  grep -qx "# $section" "${configs[@]}" || { echo "stage.sh: $name: no section '$section' in ${configs[*]}" >&2; exit 5; }
done

key=$(
  {
    echo "step $name"
    echo "command $*"
    settings
    for input in "${inputs[@]}"; do
      [ -f "$input" ] || { echo "stage.sh: $name: missing input $input" >&2; exit 3; }
      echo "input $(basename "$input") $(sha256sum < "$input" | cut -d' ' -f1)"
    done
  } | sha256sum | cut -d' ' -f1
)

mkdir -p "$stamp_dir"
stamp="$stamp_dir/$name.sha256"
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ]; then
  echo "$name: inputs unchanged, kept"
  exit 0
fi

rm -f "$stamp"
echo "$name: running"
"$@"
[ -f "$output" ] || { echo "stage.sh: $name left no $output" >&2; exit 4; }
echo "$key" > "$stamp"
