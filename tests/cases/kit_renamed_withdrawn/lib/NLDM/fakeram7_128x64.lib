/* Kit set-up case: a kit that ships fakeram7_256x256 as fakeram_256x256, on which the set-up must fail */
library (fakeram7_128x64) {
  cell (fakeram7_128x64) {
  }
}
