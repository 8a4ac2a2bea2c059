# Final DEF of a layout that extraction refused

read_db 6_final.odb
write_def 6_final.def
