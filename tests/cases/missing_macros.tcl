# Layout with macros missing on purpose for the utilization check
read_db build/final/xpic.odb
set block [ord::get_db_block]

# Remove the four weight macros, about a tenth of the core
foreach name {u_wgt_bank_0.u_sram u_wgt_bank_1.u_sram u_wgt_bank_2.u_sram u_wgt_bank_3.u_sram} {
    odb::dbInst_destroy [$block findInst $name]
}
puts "Removed the weight macros"

write_db $::env(BAD)/xpic.odb
