from .rbp_model import Engine, header_flit, payload_flits
