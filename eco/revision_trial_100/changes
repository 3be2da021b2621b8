# Trial of a metal-only change on the 100 MHz grade: revision field from 1 to 2
level snowpack_trg_100

# Revision field from 1 to 2
revision 0 0
revision 1 1
