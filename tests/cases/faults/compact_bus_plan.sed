# Length of read_data1 as in the 1.x plan
s/^\(read_data1  *\)[0-9]\{4\}\(  *met\)/\12887\2/

# dispatch3 held off met5
s/^\(dispatch3  *[0-9]*  *\)met1-met5/\1met1-met4/

# North bank row share below its routed cut
s/^\(north bank row through share  *\)[0-9]\{3\}/\1500/
