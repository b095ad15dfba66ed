stand-in view of ddc_top for the manifest check
