# Fennel-SCU DMA-side partition power intent
upf_version 2.1

set_scope .

create_power_domain PD_DMA -include_scope

create_supply_port VDD_SW
create_supply_port VSS

create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

create_supply_set SS_VDD_SW -function {power VDD_SW} -function {ground VSS}
associate_supply_set SS_VDD_SW -handle PD_DMA.primary

add_port_state VDD_SW -state {ON 1.2} -state {OFF off}
add_port_state VSS -state {GND 0.0}

# Outputs are clamped in the parent, so the partition holds no isolation of its own.
