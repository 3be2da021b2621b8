# Metal revision 1 to 2
level snowpack_trg
revision 0 0
revision 1 1
