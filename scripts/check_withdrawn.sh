#!/usr/bin/env bash
# ============================================================================
# check_withdrawn.sh
# Netlists, databases and layouts free of the withdrawn macro
# ============================================================================

set -euo pipefail

withdrawn="fakeram_256x128"
status=0

for file in "$@"; do
    if [ ! -s "$file" ]; then
        echo "FAIL $file: missing or empty"
        status=1
        continue
    fi

    case "$file" in
    *.v)
        # Any mention counts, as a cell, a module or a name
        hits=$(grep -c -w "$withdrawn" "$file" || true)
        ;;
    *.odb)
        # Masters of every library in the database, used or not
        script=$(mktemp --suffix .tcl)
        cat > "$script" <<TCL
read_db {$file}
set hits 0
foreach lib [[ord::get_db] getLibs] {
    foreach master [\$lib getMasters] {
        if {[\$master getName] eq "$withdrawn"} { incr hits }
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[\$inst getMaster] getName] eq "$withdrawn"} { incr hits }
}
puts "HITS \$hits"
TCL
        hits=$(openroad -no_init -exit "$script" 2>&1 | awk '/^HITS/ {print $2}' || true)
        rm -f "$script"
        ;;
    *.gds)
        # Cell names of the whole library, referenced or not. A name that is
        # only referenced reads as a ghost cell, so it is counted as well.
        hits=$("${PYTHON_EXE:-python3}" - "$file" "$withdrawn" 2>&1 <<'PY' | awk '/^HITS/ {print $2}'
import re
import sys

import klayout.db as db

path, withdrawn = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(path)
pattern = re.compile(r"\b" + re.escape(withdrawn) + r"\b")
names = [cell.name for cell in layout.each_cell()]
if not names:
    sys.exit("no cells in " + path)
print("HITS", sum(1 for name in names if pattern.search(name)))
PY
) || true
        ;;
    *)
        echo "FAIL $file: unknown kind"
        status=1
        continue
        ;;
    esac

    if [ -z "$hits" ]; then
        echo "FAIL $file: could not be read"
        status=1
    elif [ "$hits" -ne 0 ]; then
        echo "FAIL $file: $hits references to $withdrawn"
        status=1
    else
        echo "PASS $file: no $withdrawn"
    fi
done

exit $status
