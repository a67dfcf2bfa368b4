# a CI step and the rows of the open-items list that may leave it open
PENDING=${PENDING:-signoff/pending}
CI_LOGS=${CI_LOGS:-build/ci}

# the item that a ci_NAME row of the list leaves open: the first word after the key, or a quoted
# string there. Returns 1 for no row and 2 for a row without an item.
listed_item() {
    local row rest
    row=$(grep -m 1 "^ci_$1[[:space:]]" "$PENDING") || return 1
    rest=${row#"ci_$1"}
    rest=${rest#"${rest%%[![:space:]]*}"}
    if [[ $rest == \"* ]]; then
        rest=${rest#\"}
        [[ $rest == *\"* ]] || return 2
        item=${rest%%\"*}
    else
        item=${rest%%[[:space:]]*}
    fi
    [ -n "$item" ] || return 2
}

# a failing step stands as open only when its log names the item that its row gives
step() {
    local name=$1
    shift
    local start=$SECONDS
    local log=$CI_LOGS/$name.log
    local item=
    local found=0
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
        return
    fi
    listed_item "$name"
    case $? in
        0)
            grep -q -F -- "$item" "$log" || found=$?
            if [ "$found" -eq 0 ]; then
                listed=$((listed + 1))
                echo "OPEN $name ($((SECONDS - start)) s), its log names '$item' as listed in $PENDING: $(grep "^ci_$name[[:space:]]" "$PENDING" | cut -c1-160)"
                tail -10 "$log"
                return
            fi
            echo "FAIL $name ($((SECONDS - start)) s): $PENDING leaves '$item' open, which its log does not name"
            ;;
        2)
            echo "FAIL $name ($((SECONDS - start)) s): its row in $PENDING gives no item"
            ;;
        *)
            echo "FAIL $name ($((SECONDS - start)) s)"
            ;;
    esac
    failed=$((failed + 1))
    failures+=("$name")
    tail -25 "$log"
}
