/* Kit set-up case: a kit that ships fakeram7_256x256 as fakeram_256x256, on which the set-up must fail */
library (asap7sc7p5t_SEQ_SLVT_TT_nldm_220123) {
}
