/* Kit set-up case: a kit without fakeram_256x64, on which the set-up must fail */
library (asap7sc7p5t_SEQ_RVT_TT_nldm_220123) {
}
