#!/usr/bin/env bash
# =============================================================================
# check_base_diff.sh : files changed since the base release
# =============================================================================

# Usage: eco/check_base_diff.sh BASE_COMMIT
set -euo pipefail
trap 'echo "BASE DIFF FAIL: stopped at line $LINENO of $0"' ERR

base=${1:-}
if [[ -z $base ]]; then
  echo "BASE DIFF FAIL: no base commit given"
  exit 1
fi
cd "$(dirname "$0")/.."
if ! git rev-parse --verify --quiet "$base^{commit}" > /dev/null; then
  echo "BASE DIFF FAIL: $base is no commit"
  exit 1
fi

# =============================================================================
# Changed files
# =============================================================================

# The work tree is compared, so uncommitted and untracked files count too.
# Renames are listed as a removal and an addition, so that a file moved out
# of a base folder still shows there.
mapfile -t paths < <({
  git diff --name-only --no-renames "$base" --
  git ls-files --others --exclude-standard
} | sort -u)

failures=0
for path in "${paths[@]}"; do
  case $path in
    eco/* | runs/* | doc/* | .ci/* | README.rst | Makefile) ;;
    signoff/snoop_slice_eco.toml | signoff/snoop_top_eco.toml) ;;
    *)
      echo "BASE DIFF FAIL: $path"
      failures=$((failures + 1))
      ;;
  esac
done

# =============================================================================
# Makefile
# =============================================================================

# Class of every line of a Makefile: ECO for the eco/eco.mk include, for
# variables and rules whose names begin with ECO or eco, for their recipe
# and continuation lines, and for comments and blank lines ahead of them.
# Prints NUMBER CLASS for the line numbers given on standard input.
classify() {
  awk -v wanted_file=/dev/stdin '
    function eco_name(name) {
      sub(/^(\$\(|\$\{)/, "", name)
      return name ~ /^(ECO|eco)/
    }
    function all_eco(list,    names, count, i) {
      count = split(list, names, /[ \t]+/)
      for (i = 1; i <= count; i++) {
        if (names[i] != "" && !eco_name(names[i])) return 0
      }
      return count > 0
    }
    BEGIN {
      while ((getline number < wanted_file) > 0) wanted[number] = 1
    }
    {
      line = $0
      if (continued) {
        class[NR] = last
      } else if (in_define) {
        class[NR] = last
        if (line ~ /^[ \t]*endef/) in_define = 0
      } else if (line ~ /^\t/ && in_rule) {
        class[NR] = rule_class
      } else if (line ~ /^[ \t]*(#.*)?$/) {
        class[NR] = "pending"
      } else {
        in_rule = 0
        if (line ~ /^-?include[ \t]+eco\/eco\.mk[ \t]*$/) {
          last = "ECO"
        } else if (line ~ /^[ \t]*define[ \t]/) {
          name = line
          sub(/^[ \t]*define[ \t]+/, "", name)
          sub(/[ \t].*$/, "", name)
          last = eco_name(name) ? "ECO" : "BASE"
          in_define = 1
        } else if (line ~ /^(export[ \t]+|override[ \t]+)?[^:#= \t]+[ \t]*(::?=|:::=|\?=|\+=|!=|=)/) {
          name = line
          sub(/^(export[ \t]+|override[ \t]+)/, "", name)
          sub(/[ \t]*(::?=|:::=|\?=|\+=|!=|=).*$/, "", name)
          last = eco_name(name) ? "ECO" : "BASE"
        } else if (line ~ /^[^\t#][^:#]*:/) {
          targets = line
          sub(/:.*$/, "", targets)
          prerequisites = line
          sub(/^[^:]*::?/, "", prerequisites)
          sub(/[;#|].*$/, "", prerequisites)
          gsub(/^[ \t]+|[ \t]+$/, "", targets)
          gsub(/^[ \t]+|[ \t]+$/, "", prerequisites)
          if (targets == ".PHONY") {
            last = all_eco(prerequisites) ? "ECO" : "BASE"
          } else {
            last = all_eco(targets) ? "ECO" : "BASE"
          }
          in_rule = 1
          rule_class = last
        } else {
          last = "BASE"
        }
        class[NR] = last
        for (i = NR - 1; i > 0 && class[i] == "pending"; i--) class[i] = last
      }
      continued = line ~ /\\$/
    }
    END {
      for (i = NR; i > 0 && class[i] == "pending"; i--) class[i] = last == "" ? "BASE" : last
      for (number in wanted) print number, (number in class ? class[number] : "BASE")
    }' "$1"
}

if printf '%s\n' "${paths[@]}" | grep -qx Makefile; then
  scratch=$(mktemp -d)
  trap 'rm -rf "$scratch"' EXIT
  git show "$base:Makefile" > "$scratch/old" 2> /dev/null || : > "$scratch/old"
  cp Makefile "$scratch/new" 2> /dev/null || : > "$scratch/new"

  # Line numbers of the removed and added lines, from the hunk headers
  git diff -U0 --no-renames "$base" -- Makefile | awk -v old="$scratch/old_lines" -v new="$scratch/new_lines" '
    /^@@/ {
      split($2, removed, ",")
      split($3, added, ",")
      removed_count = removed[2] == "" ? 1 : removed[2]
      added_count = added[2] == "" ? 1 : added[2]
      for (i = 0; i < removed_count; i++) print -removed[1] + i > old
      for (i = 0; i < added_count; i++) print added[1] + i > new
    }'
  touch "$scratch/old_lines" "$scratch/new_lines"

  for side in old new; do
    sign=$([[ $side == old ]] && echo - || echo +)
    while read -r number class; do
      text=$(sed -n "${number}p" "$scratch/$side")
      if [[ $class == ECO ]]; then
        echo "BASE DIFF Makefile ${sign}${number} ECO  $text"
      else
        echo "BASE DIFF FAIL: Makefile ${sign}${number} is no ECO line: $text"
        failures=$((failures + 1))
      fi
    done < <(classify "$scratch/$side" < "$scratch/${side}_lines" | sort -n)
  done
fi

# =============================================================================
# Result
# =============================================================================

if ((failures > 0)); then
  echo "BASE DIFF FAIL: $failures paths or Makefile lines outside the ECO files, ${#paths[@]} files differ from $base"
  exit 1
fi
echo "BASE DIFF PASS: ${#paths[@]} files differ from $base, all ECO files"
printf '  %s\n' "${paths[@]}"
