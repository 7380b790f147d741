#!/usr/bin/env bash
# Derived seven-layer platform against the kit it came from
#   tests/stack/check_stack.sh        the derived platform passes and a copy with M8 left in fails
#   tests/stack/check_stack.sh DIR    checks DIR alone

set -u
kit=${KIT_PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
derived=${STACK_DIR:-build/platform/asap7_m7}
here=$(cd "$(dirname "$0")" && pwd)
tech=lef/asap7_tech_1x_201209.lef
words='M8|M9|V7|V8|V9|Pad'
numbers='75|80|85|90|95'

check_platform() {
    local dir=$1 findings=0 file pattern hunks leftover line
    note() { echo "  $*"; findings=$((findings + 1)); }

    for file in $tech rcx_patterns.rules setRC.tcl openRoad/make_tracks.tcl KLayout/asap7.lyt KLayout/asap7.lyp; do
        if [ ! -f "$dir/$file" ] || [ -L "$dir/$file" ]; then
            note "$file: missing, or a link to the kit"
            continue
        fi
        if cmp -s "$kit/$file" "$dir/$file"; then
            note "$file: the same as the kit's"
        fi
        # Files of blocks lose whole blocks, the others single lines
        each_line=0
        case $file in
            rcx_patterns.rules) pattern="^< Metal ([89]|10) |UNDER ([89]|10)\$" ;;
            KLayout/asap7.lyp) pattern="<(name|source)>($numbers) */" ;;
            $tech) pattern="(^|[^A-Za-z0-9_])($words)([^A-Za-z0-9_]|\$)" ;;
            *) pattern="(^|[^A-Za-z0-9_])($words)([^A-Za-z0-9_]|\$)"; each_line=1 ;;
        esac

        # Only deletions, each of which names a removed layer
        hunks=$(diff "$kit/$file" "$dir/$file" | awk -v pattern="$pattern" -v each_line=$each_line '
            function close_run() {
                if (kind == "d" && !named) print "a deleted run names no removed layer at " at
                if (kind == "c" && (old != 1 || new != 1)) print "a changed run of " old " lines at " at
            }
            /^[0-9]/ { close_run(); at = $0; kind = $0; sub(/^[0-9,]*/, "", kind)
                       kind = substr(kind, 1, 1); named = 0; old = 0; new = 0; next }
            /^</ { old++; if ($0 ~ pattern) named = 1; else if (each_line && kind == "d") print "deleted: " substr($0, 3, 100) }
            /^>/ { new++; if ($0 !~ /^> LayerCount 7$/ && $0 !~ /^>  *<layer-map>layer_map\(/) print "added or changed: " substr($0, 3, 100) }
            /^\\/ { print "the end of the file differs" }
            END { close_run() }')
        if [ -n "$hunks" ]; then
            while IFS= read -r line; do note "$file: $line"; done <<< "$hunks"
        fi

        # Nothing of a removed layer is left
        case $file in
            rcx_patterns.rules) leftover=$(grep -nE "^Metal ([89]|10) |UNDER ([89]|10)\$|^LayerCount (8|9|10)" "$dir/$file") ;;
            KLayout/asap7.lyp) leftover=$(grep -nE "<source>($numbers)/" "$dir/$file") ;;
            *) leftover=$(grep -nwE "$words" "$dir/$file") ;;
        esac
        if [ -n "$leftover" ]; then
            while IFS= read -r line; do note "$file: left in: ${line:0:100}"; done <<< "$(head -3 <<< "$leftover")"
        fi
    done

    # Every block that names no removed layer is still there
    local kept_blocks
    kept_blocks=$(awk -v words="^($words)\$" '
        name == "" && /^(LAYER|VIA|VIARULE|SITE|MACRO) / { name = $2; head = $0; gone = ($1 == "LAYER" && $2 ~ words); next }
        name != "" && $1 == "LAYER" && $2 ~ words { gone = 1 }
        name != "" && $1 == "END" && $2 == name { if (!gone) print head; name = "" }' "$kit/$tech")
    [ "$kept_blocks" = "$(grep -E '^(LAYER|VIA|VIARULE|SITE|MACRO) ' "$dir/$tech")" ] ||
        note "$tech: the layers, vias and via rules differ beyond the removed layers"
    [ "$(grep '^Metal' "$kit/rcx_patterns.rules" | awk '{ for (i = 2; i <= NF; i++) if ($i ~ /^[0-9]+$/ && $i > 7) next; print }')" = \
      "$(grep '^Metal' "$dir/rcx_patterns.rules")" ] ||
        note "rcx_patterns.rules: the sections differ beyond the removed layers"
    [ "$(grep '<name>' "$kit/KLayout/asap7.lyp" | grep -vE "<name>($numbers) ")" = "$(grep '<name>' "$dir/KLayout/asap7.lyp")" ] ||
        note "KLayout/asap7.lyp: the layer properties differ beyond the removed layers"

    # The layer map keeps every other entry
    local kit_map dir_map
    kit_map=$(grep -o "layer_map('[^)]*')" "$kit/KLayout/asap7.lyt" | tr ';' '\n' | grep -vE "'($words)(\.[A-Z]+)? :")
    dir_map=$(grep -o "layer_map('[^)]*')" "$dir/KLayout/asap7.lyt" | tr ';' '\n')
    [ "$kit_map" = "$dir_map" ] || note "KLayout/asap7.lyt: the layer map differs beyond the removed layers"

    # The LEF reads back with the kit's layers up to M7, and nothing above
    local script layers kit_layers dir_layers
    script=$(mktemp --suffix .tcl)
    cat > "$script" <<TCL
foreach {name lef} {kit $(realpath "$kit/$tech") derived $(realpath "$dir/$tech")} {
    set db [odb::dbDatabase_create]
    odb::read_lef \$db \$lef
    puts "\$name [lmap layer [[\$db getTech] getLayers] { \$layer getName }]"
}
TCL
    layers=$(cd /tmp && openroad -no_init -no_splash -exit "$script" 2>&1)
    rm -f "$script"
    kit_layers=$(sed -n 's/^kit //p' <<< "$layers" | sed 's/\( M7\) .*/\1/')
    dir_layers=$(sed -n 's/^derived //p' <<< "$layers")
    if [ -z "$kit_layers" ] || [ -z "$dir_layers" ]; then
        note "$tech: could not be read back: $(grep -m1 -i error <<< "$layers")"
    elif [ "$kit_layers" != "$dir_layers" ]; then
        note "$tech: layers read back as: $dir_layers"
    fi

    # Everything else is the kit's
    local entry
    for entry in "$kit"/*; do
        entry=$(basename "$entry")
        [ "$entry" = openlane ] && continue
        [ -e "$dir/$entry" ] || note "$entry: missing"
    done

    [ "$findings" -eq 0 ]
}

if [ $# -gt 0 ]; then
    echo "$1 against $kit:"
    if check_platform "$1"; then echo "  clean"; else exit 1; fi
    exit 0
fi

passed=0
failed=0
echo "derived platform $derived:"
if check_platform "$derived"; then
    echo "  clean"
    passed=$((passed + 1))
else
    failed=$((failed + 1))
fi

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
cp -RP "$derived/." "$scratch/"
rm -f "$scratch/$tech"
awk -v fragment="$here/../cases/stack/m8_left_in.lef" '
    /^END LIBRARY/ { while ((getline line < fragment) > 0) print line }
    { print }' "$derived/$tech" > "$scratch/$tech"
echo "copy with V7 and M8 left in (must fail):"
if check_platform "$scratch"; then
    echo "  clean, so the check is broken"
    failed=$((failed + 1))
else
    passed=$((passed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
