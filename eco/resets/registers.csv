instance,register
spare_g06_ff2,u_apb_bridge.penable_delay[0]
spare_g06_ff1,u_apb_bridge.penable_delay[1]
spare_g06_ff0,u_apb_bridge.settled
