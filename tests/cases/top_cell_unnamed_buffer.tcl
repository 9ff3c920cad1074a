# Deliberate test fault: adds one buffer under a name that no category of the
# cell breakdown knows, so that the breakdown must fail instead of counting it
# as logic.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$master eq "NULL"} {
  puts "no BUFx2_ASAP7_75t_R"
  exit 1
}
odb::dbInst_create $block $master spare_buffer_0

write_db $::env(OUTPUT_DB)
