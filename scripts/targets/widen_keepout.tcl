read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# KEEP-OUT OVER THE CORE
# Stretches the monitor's hard placement blockage over the whole core, so that
# every bus segment crosses it on M1 to M5.
set core [$block getCoreArea]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
        odb::dbBlockage_destroy $blockage
    }
}
odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [$core yMax]
write_db $::env(WIDE_KEEPOUT_DB)
