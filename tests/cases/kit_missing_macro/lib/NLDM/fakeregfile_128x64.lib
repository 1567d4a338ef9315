/* Kit set-up case: a kit without fakeram_256x64, on which the set-up must fail */
library (fakeregfile_128x64) {
  cell (fakeregfile_128x64) {
  }
}
