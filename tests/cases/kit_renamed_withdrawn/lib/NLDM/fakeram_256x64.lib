/* Kit set-up case: a kit that ships fakeram7_256x256 as fakeram_256x256, on which the set-up must fail */
library (fakeram_256x64) {
  cell (fakeram_256x64) {
  }
}
