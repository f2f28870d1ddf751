run,level,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,area_um2,cells,note
wedge_synth_1,clu_wedge,7e8959d,synth,,,,,8668,38568,first synthesis at full size; 6250 flops; 11 macros; Liberty area incl. macros
