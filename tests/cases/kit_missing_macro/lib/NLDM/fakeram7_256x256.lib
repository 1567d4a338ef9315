/* Kit set-up case: the withdrawn shape under its own name, present because the macro list refuses a kit without it */
library (fakeram7_256x256) {
  cell (fakeram7_256x256) {
  }
}
