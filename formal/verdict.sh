# ============================================================================
# verdict.sh
# Proof runs and verdicts shared by the formal drivers
# ============================================================================

# The functions read the driver's label, log and limit, so these must be set
# before the first call. A verdict prints one FORMAL PASS or FORMAL FAIL line
# and ends the driver.

require_tools() {
    local tool
    for tool in "$@"; do
        if ! command -v "$tool" > /dev/null; then
            echo "FORMAL FAIL $label: $tool not found"
            exit 1
        fi
    done
}

fail_on_timeout() {
    if [ "$status" -eq 124 ]; then
        echo "FORMAL FAIL $label: no verdict within $limit s, see $log"
        exit 1
    fi
}

# ----------------------------------------------------------------------------
# Equivalence by induction
# ----------------------------------------------------------------------------

equiv_run() {
    start=$SECONDS
    timeout "$limit" yosys -q -l "$log" "$@" > /dev/null 2>&1
    status=$?
    elapsed=$((SECONDS - start))
}

equiv_verdict() {
    local from last_status proven unproven names
    fail_on_timeout

    # Only the last equiv_status counts. The one after equiv_simple lists the
    # cells left for the induction.
    from=$(grep -n 'Executing EQUIV_STATUS pass' "$log" | tail -n 1 | cut -d: -f1)
    last_status=$(tail -n +"${from:-1}" "$log")

    proven=$(sed -n 's/^ *Of those cells \([0-9]*\) are proven and 0 are unproven\.$/\1/p' <<< "$last_status")
    if [ "$status" -eq 0 ] && [ -n "$proven" ] && grep -q '^ *Equivalence successfully proven!$' <<< "$last_status"; then
        echo "FORMAL PASS $label: $proven of $proven equivalence points proven in $elapsed s"
        exit 0
    fi

    # An unproven invariant has 1'1 as its gold side, so the name is taken
    # from the last wire of the line, gold or gate.
    unproven=$(sed -n 's/^ERROR: Found \([0-9]*\) unproven \$equiv cells.*/\1/p' "$log")
    if [ -n "$unproven" ]; then
        names=$(grep '^ *Unproven \$equiv ' <<< "$last_status" \
            | sed -E 's/.*\\([^ ]+)_(gold|gate)( \[[0-9]+\])?$/\1/' | sort | uniq -c \
            | awk '{ printf "%s%s %s", (NR > 1 ? ", " : ""), $2, $1 }')
        echo "FORMAL FAIL $label: $unproven unproven ($names) in $elapsed s"
    else
        echo "FORMAL FAIL $label: yosys exit $status without a verdict, see $log"
        grep '^ERROR' "$log"
    fi
    exit 1
}

# ----------------------------------------------------------------------------
# Safety property by PDR
# ----------------------------------------------------------------------------

# The clock starts before the model is written, so the time reported covers
# both the Yosys and the ABC run.
pdr_model() {
    start=$SECONDS
    yosys -q -l "$log" "$@" > /dev/null 2>&1
    status=$?
    if [ $status -ne 0 ]; then
        echo "FORMAL FAIL $label: yosys exit $status, see $log"
        grep '^ERROR' "$log"
        exit 1
    fi
}

pdr_run() {
    timeout "$limit" yosys-abc -c "$1" >> "$log" 2>&1
    status=$?
    elapsed=$((SECONDS - start))
}

# Arguments: the claim proved, and the failure seen in the reported frame
pdr_verdict() {
    local frame
    fail_on_timeout

    if grep -q '^Property proved' "$log"; then
        echo "FORMAL PASS $label: $1, proved in $elapsed s"
        exit 0
    fi

    frame=$(sed -n 's/.*was asserted in frame \([0-9]*\).*/\1/p' "$log" | head -n 1)
    if [ -n "$frame" ]; then
        echo "FORMAL FAIL $label: $2 in frame $frame, in $elapsed s"
    else
        echo "FORMAL FAIL $label: no verdict, see $log"
    fi
    exit 1
}
