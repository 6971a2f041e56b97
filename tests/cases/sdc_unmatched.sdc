set_false_path -to [get_pins u_ingress/no_such_register/D]
