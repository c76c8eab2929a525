# Parasitics of a routed level at each corner

set database $::env(HANDOFF_DATABASE)
set rules $::env(HANDOFF_RULES)
set out $::env(HANDOFF_OUT)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
puts "handoff_extract: reading $database"
read_db $database

# Extract with the kit's one set of rules, for the typical corner
puts "handoff_extract: extracting with $rules"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
file mkdir $out
write_spef $out/wexford_mte_typ.spef
puts "handoff_extract: wrote $out/wexford_mte_typ.spef"

# Scale the capacitance to stand for the maximum and minimum RC corners
# The rules have no corners of their own, so the slow and fast files take 1.12 and 0.88 times
# the extracted capacitance, as the block's sign-off does. Each adjust_rc scales the extracted
# values, not the last adjusted ones.
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/wexford_mte_slow.spef
puts "handoff_extract: wrote $out/wexford_mte_slow.spef"
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $out/wexford_mte_fast.spef
puts "handoff_extract: wrote $out/wexford_mte_fast.spef"
