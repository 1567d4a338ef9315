/* Kit set-up case: the withdrawn fakeram7_256x256 under another file name, which the set-up must find by its cell name */
library (fakeram_256x256) {
  cell (fakeram7_256x256) {
  }
}
