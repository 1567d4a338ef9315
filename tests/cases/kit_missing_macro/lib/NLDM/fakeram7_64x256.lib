/* Kit set-up case: a kit without fakeram_256x64, on which the set-up must fail */
library (fakeram7_64x256) {
  cell (fakeram7_64x256) {
  }
}
