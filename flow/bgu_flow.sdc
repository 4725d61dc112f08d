source $::env(BGU_ROOT)/constraints/bgu_func.sdc

# Scan enable is left free in the flow so that shift paths get hold repair. Sign-off holds it per mode.
unset_case_analysis [get_ports scan_enable]
