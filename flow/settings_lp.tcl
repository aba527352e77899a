# release 1.4: the RAM gates, each on the nearest free sites beside its macro's clock pin
set ram_gate_cell ICGx4_ASAP7_75t_R

# register-map changes are the commonest metal ECO, so the base keeps clusters at the control core's registers
# and at each classifier's table registers, whatever the share of their tiles: group, register names, clusters
set spare_register_floors {
    control_core {^u_control\.u_core\.} 4
    classifier_0 {^g_copy\[0\]\.u_classifier\.(table_|access_delayed)} 2
    classifier_1 {^g_copy\[1\]\.u_classifier\.(table_|access_delayed)} 2
}

# reach of each group: the clusters that a change of ECO 2's size needs, 16 flops and 168 gates
set spare_register_change {16 168}
