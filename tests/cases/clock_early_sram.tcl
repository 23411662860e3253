# Planted fault for the clock report: the first SRAM clock pin, or the clock gate in front of it, is moved
# onto the net at the root of the clk tree, so that its macro is clocked well before the registers.
read_db $env(CASE_DB_IN)
set block [ord::get_db_block]
set root_net [[$block findBTerm clk] getNet]

set moved ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || $moved ne ""} {
        continue
    }
    set pin [$inst findITerm clk0]
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [regexp {dlclkp} [[[$iterm getInst] getMaster] getName]]} {
            set pin [[$iterm getInst] findITerm CLK]
        }
    }
    $pin disconnect
    $pin connect $root_net
    set moved [[$pin getInst] getName]/[[$pin getMTerm] getName]
}
if {$moved eq ""} {
    error "clock_early_sram: no SRAM clock pin found"
}
puts "clock_early_sram: $moved moved onto [$root_net getName]"
write_db $env(CASE_DB_OUT)
