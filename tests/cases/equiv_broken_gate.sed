# The first OA21 gate of the netlist gets the nets of its A1 and B pins exchanged.
0,/^ OA21x2_ASAP7_75t_R /{
/^ OA21x2_ASAP7_75t_R /{
N
N
s/(\.A1(\([^)]*\)),\(\n    \.A2([^)]*),\)\n    \.B(\([^)]*\)),/(.A1(\3),\2\n    .B(\1),/
}
}
