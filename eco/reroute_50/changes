# Reroute of 50 nets, to time the ECO stage's routing
# The register file's level settings, rerouted with no change of function
level snowpack_trg
reroute u_register_file.levels_setting[0]
reroute u_register_file.levels_setting[1]
reroute u_register_file.levels_setting[2]
reroute u_register_file.levels_setting[3]
reroute u_register_file.levels_setting[4]
reroute u_register_file.levels_setting[5]
reroute u_register_file.levels_setting[6]
reroute u_register_file.levels_setting[7]
reroute u_register_file.levels_setting[8]
reroute u_register_file.levels_setting[9]
reroute u_register_file.levels_setting[10]
reroute u_register_file.levels_setting[11]
reroute u_register_file.levels_setting[12]
reroute u_register_file.levels_setting[13]
reroute u_register_file.levels_setting[14]
reroute u_register_file.levels_setting[15]
reroute u_register_file.levels_setting[16]
reroute u_register_file.levels_setting[17]
reroute u_register_file.levels_setting[18]
reroute u_register_file.levels_setting[19]
reroute u_register_file.levels_setting[20]
reroute u_register_file.levels_setting[21]
reroute u_register_file.levels_setting[22]
reroute u_register_file.levels_setting[23]
reroute u_register_file.levels_setting[24]
reroute u_register_file.levels_setting[25]
reroute u_register_file.levels_setting[26]
reroute u_register_file.levels_setting[27]
reroute u_register_file.levels_setting[28]
reroute u_register_file.levels_setting[29]
reroute u_register_file.levels_setting[30]
reroute u_register_file.levels_setting[31]
reroute u_register_file.levels_setting[32]
reroute u_register_file.levels_setting[33]
reroute u_register_file.levels_setting[34]
reroute u_register_file.levels_setting[35]
reroute u_register_file.levels_setting[36]
reroute u_register_file.levels_setting[37]
reroute u_register_file.levels_setting[38]
reroute u_register_file.levels_setting[39]
reroute u_register_file.levels_setting[40]
reroute u_register_file.levels_setting[41]
reroute u_register_file.levels_setting[42]
reroute u_register_file.levels_setting[43]
reroute u_register_file.levels_setting[44]
reroute u_register_file.levels_setting[45]
reroute u_register_file.levels_setting[46]
reroute u_register_file.levels_setting[47]
reroute u_register_file.levels_setting[48]
reroute u_register_file.levels_setting[49]
