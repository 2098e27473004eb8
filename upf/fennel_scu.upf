# Fennel-SCU power intent, top level
upf_version 2.1

set_scope .

# domains
create_power_domain PD_TOP -include_scope
create_power_domain PD_DMA -elements {u_dma}

# supplies: VDD always on, VDD_SW cut by the board regulator in standby, VSS shared
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

create_supply_set SS_VDD -function {power VDD} -function {ground VSS}
create_supply_set SS_VDD_SW -function {power VDD_SW} -function {ground VSS}

associate_supply_set SS_VDD -handle PD_TOP.primary
associate_supply_set SS_VDD_SW -handle PD_DMA.primary

# power states
add_port_state VDD -state {ON 1.2}
add_port_state VDD_SW -state {ON 1.2} -state {OFF off}
add_port_state VSS -state {GND 0.0}

create_pst fennel_pst -supplies {VDD VDD_SW VSS}
add_pst_state run -pst fennel_pst -state {ON ON GND}
add_pst_state standby -pst fennel_pst -state {ON OFF GND}

# Both rails are 1.2 V, so no level shifters are needed.
set_level_shifter no_shift -domain PD_DMA -applies_to both -rule both -no_shift

# Isolation is in the RTL, because the library has no isolation cells. The strategies below
# are implemented by the parent's clamp instances u_clamp_link, u_clamp_scan, u_clamp_dma0 to
# u_clamp_dma3 and u_clamp_mem (clamp_and, low while clamped) and u_clamp_idle (clamp_or, high
# while clamped), so no tool is to insert more. clamp_pass is low and clamp_force high from
# before VDD_SW falls until after it is good again, and both are open in test mode.
set_isolation iso_dma_low -domain PD_DMA \
    -isolation_supply_set SS_VDD \
    -clamp_value 0 \
    -applies_to outputs \
    -isolation_signal clamp_pass -isolation_sense low \
    -location parent

set_isolation iso_dma_high -domain PD_DMA \
    -isolation_supply_set SS_VDD \
    -clamp_value 1 \
    -elements {u_dma/dma_idle} \
    -isolation_signal clamp_force -isolation_sense high \
    -location parent

# The partition's state is lost in standby; it is reset by the power controller on the way up.
