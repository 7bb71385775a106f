518d5c15eaa925fe7a7993ed436cfd3d72583e5176100e2754be2adf6f9245a4  ovd.v
c99cf3fd6c3db0e788b847660a2d5e8228eb474a84b5131f98179c214daa83af  ovd_pg.v
