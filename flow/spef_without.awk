# Copies a SPEF without the nets named in a list (one name a line, escapes ignored), or with
# only those nets when run with -v keep=1: the first file is the list, the second the SPEF.
# A net is found through the SPEF's name map, or by its own name where the SPEF has none
# (estimate_parasitics writes none). The count of nets left out, then of nets kept, goes to
# stderr. Used by flow/eco.tcl.
FNR == NR { gsub(/\\/, ""); if ($0 != "") listed_name[$0] = 1; next }
/^\*NAME_MAP/ { in_map = 1; print; next }
in_map && /^\*[0-9]+ / { name = $2; gsub(/\\/, "", name); if (name in listed_name) listed_index[$1] = 1; print; next }
in_map && /^\*[A-Z]/ { in_map = 0 }
/^\*D_NET / {
  name = $2
  gsub(/\\/, "", name)
  listed = ($2 in listed_index) || (name in listed_name)
  if (listed != (keep + 0)) { dropping = 1; dropped++; next }
  kept++
}
dropping { if (/^\*END/) dropping = 0; next }
{ print }
END { print dropped + 0, kept + 0 > "/dev/stderr" }
