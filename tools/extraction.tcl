# Extraction engine of the layout tool

set_extraction_version e6c046fa
