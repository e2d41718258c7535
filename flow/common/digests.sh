#!/bin/sh
# Stage digests of one level's build folder, for comparing two builds stage by stage.
# For each file that a stage writes, in flow order: its SHA-256 and size, or "missing".
# The SPEF's *DATE line is left out of its digest, and so are the synthesis netlist's src
# attributes, which give the RTL's path from the folder that synthesis ran in and so differ
# between two checkouts. The GDS is not listed, since its structures carry the time they
# were written.
# Usage: flow/common/digests.sh BUILD_FOLDER   (build/mtr_tile or build/mtr_top)
set -eu
build=${1:?usage: digests.sh BUILD_FOLDER}
[ -d "$build" ] || { echo "digests: no folder $build" >&2; exit 1; }
level=$(basename "$build")
for stage in 1_synth.v 2_1_floorplan.odb 2_2_pdn.odb 2_floorplan.odb 3_place.odb 4_cts.odb \
  5_1_grt.odb 5_2_route.odb 5_3_eco_repair.odb 5_3_eco.odb 6_final.odb 6_final.def 6_final.v \
  6_final_pg.v 6_final.spef $level.lef ${level}_slow.lib ${level}_fast.lib ${level}_typical.lib; do
  file=$build/$stage
  if [ ! -f "$file" ]; then
    printf '%-22s missing\n' "$stage"
  elif [ "$stage" = 1_synth.v ]; then
    printf '%-22s %s %s bytes (without src attributes)\n' "$stage" \
      "$(grep -v '^ *(\* src = "[^"]*" \*)$' "$file" | sha256sum | cut -c1-64)" "$(wc -c < "$file")"
  elif [ "${stage##*.}" = spef ]; then
    printf '%-22s %s %s bytes (without *DATE)\n' "$stage" \
      "$(grep -v '^\*DATE' "$file" | sha256sum | cut -c1-64)" "$(wc -c < "$file")"
  else
    printf '%-22s %s %s bytes\n' "$stage" "$(sha256sum < "$file" | cut -c1-64)" "$(wc -c < "$file")"
  fi
done
