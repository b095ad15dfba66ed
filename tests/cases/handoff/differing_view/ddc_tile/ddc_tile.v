stand-in view of ddc_tile for the manifest check
